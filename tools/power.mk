# ACTIVITY POWER
# The simulator builds the gate-level bench and its activity probe as one binary. Cell delays are
# left out, so no glitch is counted, and registers without a reset start at zero.
POWER_THREADS ?= 4
POWER_SIMULATE = poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module power_activity --build-jobs $(POWER_THREADS) -j $(POWER_THREADS)
