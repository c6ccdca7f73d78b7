# SIMULATOR
SIM       ?= poppy sim
SIM_FLAGS ?= --timescale 1ns/1ps --threads 1
SIM_TOP   ?= --top
SIM_SEED  ?= --seed
