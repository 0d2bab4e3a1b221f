#!/bin/bash
# Fails on the first tool of the flow that is not on PATH.
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator klayout yosys-abc; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
