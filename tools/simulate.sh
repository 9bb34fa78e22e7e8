#!/usr/bin/env bash
# Simulator wrapper
set -u

usage() {
    echo "usage: tools/simulate.sh --top NAME [--seed N] [--threads N] [--timescale U/P] [-f LIST] [-D NAME[=VALUE]] [-I DIR]" >&2
    echo "       [--activity FILE.saif --activity-scope PATH [--activity-from STEPS]] FILE.. [+PLUSARG..]" >&2
    exit 2
}

# Take only the options that every simulator of the team can map
# The thread count caps the compile too, which otherwise takes every core.
words=()
top=""
while [ $# -gt 0 ]; do
    case $1 in
        --top) top=$2; words+=(--top "$2"); shift 2 ;;
        --seed) words+=(--seed "$2"); shift 2 ;;
        --threads) words+=(--threads "$2" --build-threads "$2"); shift 2 ;;
        --timescale) words+=(--timescale "$2"); shift 2 ;;
        -f) words+=(-f "$2"); shift 2 ;;
        -D) words+=(-D "$2"); shift 2 ;;
        -D*) words+=("$1"); shift ;;
        -I) words+=(-I "$2"); shift 2 ;;
        -I*) words+=("$1"); shift ;;
        --activity) words+=(--activity "$2"); shift 2 ;;
        --activity-scope) words+=(--activity-scope "$2"); shift 2 ;;
        --activity-from) words+=(--activity-from "$2"); shift 2 ;;
        +*) words+=("$1"); shift ;;
        -h|--help) usage ;;
        -*) echo "simulate.sh: unknown option $1" >&2; usage ;;
        *) words+=("$1"); shift ;;
    esac
done
[ -n "$top" ] || usage

# Compile and run; the exit code is 1 on an error or a failed assertion
exec poppy sim "${words[@]}"
