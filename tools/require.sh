#!/usr/bin/env bash
# Tools that come with the machine and cannot be installed by CI
missing=0
for tool in gatesyn laypnr eqcheck poppy signoff verilator yosys openroad; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
