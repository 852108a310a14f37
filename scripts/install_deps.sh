#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# install_deps.sh  install packages the checks need
# ----------------------------------------------------------------------------
set -euo pipefail

# Tools that must come with the machine
for tool in signoff openroad yosys verilator iverilog klayout sta; do
    if ! command -v "$tool" >/dev/null; then
        echo "install_deps: $tool is not on PATH" >&2
        exit 1
    fi
done

# Python packages
if ! python3 -c "import pytest, numpy" 2>/dev/null; then
    python3 -m pip install --quiet pytest numpy
fi
