# Global route set-up

# Keep the logic's form in the repairs after global routing: no pin swaps
# and no rebuilt cones, which leave the sign-off rtl check a SAT pass too
# long to finish
set_opt_config -keep_logic 1
