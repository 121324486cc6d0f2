# Tool commands of the project's own checks

CHECK_THREADS ?= 4

# Timer sessions of the clock check
CLOCK_TIMER = timeout 900 laypnr -threads $(CHECK_THREADS) -exit

# Instance names that hold repair gives its buffers
HOLD_BUFFER_NAMES = hold[0-9]+

# Scan shift in four states, with the cells' timing paths off
SCAN_SIM = timeout 1800 poppy sim -nospecify --timescale 1ns/1ps --top scan_shift_tb --seed 1 \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
