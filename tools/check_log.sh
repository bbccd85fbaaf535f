#!/bin/sh
# ==============================================================================
# check_log.sh : fail on constraints that matched nothing
# ==============================================================================

# Synthesis reports every SDC command that failed or named nothing as
# SDC-002. The router reports names that match nothing, and exceptions left
# with an empty list, as STA warnings.
patterns='\[SDC-002\]|\[(WARNING|ERROR) STA-[0-9]+\] .*(not found|names nothing|does nothing|no library cell)'

status=0
for log in "$@"; do
    if [ ! -f "$log" ]; then
        echo "$log: no such log"
        status=1
    elif grep -E -H -n "$patterns" "$log"; then
        status=1
    fi
done

if [ $status -ne 0 ]; then
    echo "constraints or queries above match nothing"
fi
exit $status
