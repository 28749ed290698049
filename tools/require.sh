#!/bin/bash
# the tools that the make targets call, all from the machine image
status=0
for command in gatesyn laypnr poppy eqcheck openroad yosys verilator signoff; do
  if ! command -v "$command" >/dev/null; then
    echo "missing tool: $command"
    status=1
  fi
done
exit $status
