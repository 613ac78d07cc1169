# four-state scan shift run: files, chain count, chain file
scan_shift_run = $(SIM) sim --timescale 1ns/1ps --threads $(THREADS) -DFUNCTIONAL $(1) --top scan_shift_tb \
  -GCHAINS=$(2) +chains=$(3)
