# GATE-LEVEL SIMULATION
# Netlists run without timing and from an all-unknown start, with the cell models that
# scripts/checks.mk builds from the Liberty files.
SIMULATE = poppy sim --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify
