#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# require.sh
# Stops when a tool that the flow calls is missing
# ----------------------------------------------------------------------------

status=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout make python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status
