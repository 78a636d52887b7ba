#!/usr/bin/env bash
set -euo pipefail

# The project's tools are installed on the machine and come from no package registry, so a
# missing one stops the run.
for command in gatesyn laypnr eqcheck poppy verilator openroad sta yosys signoff; do
    command -v "$command" > /dev/null || { echo "missing tool: $command"; exit 1; }
done
