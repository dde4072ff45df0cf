#!/bin/bash
# Installed tools, kit and flow that the checks need
set -u

missing=0
for tool in signoff poppy gatesyn laypnr eqcheck openroad klayout yosys yosys-abc sby; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done

if [ ! -d "${PDK_ROOT:-}/ihp-sg13g2" ]; then
  echo "missing kit: ${PDK_ROOT:-}/ihp-sg13g2"
  missing=1
fi
if [ ! -d "${FLOW_HOME:-}" ]; then
  echo "missing flow: ${FLOW_HOME:-}"
  missing=1
fi

exit $missing
