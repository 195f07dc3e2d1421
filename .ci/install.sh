#!/usr/bin/env bash
# packages that the checks use beyond the machine's image
set -eu
python3 -c "import pytest" 2>/dev/null || python3 -m pip install --quiet pytest
for tool in signoff verilator openroad yosys klayout; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
