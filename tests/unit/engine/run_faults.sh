#!/bin/sh
# Run the engine bench with each injected fault; every one must fail.
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/engine"
status=0
for fault in read_latency write_bank stall order; do
  if "$build/obj/engine_tb" +fault=$fault > "$build/fault_$fault.log" 2>&1; then
    echo "fault $fault: not detected"
    status=1
  else
    echo "fault $fault: detected"
  fi
done
exit $status
