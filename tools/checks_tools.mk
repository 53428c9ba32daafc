# simulator of the project's own checks

CHECK_THREADS ?= 3

# simulate FILE_LIST TOP INCLUDE_DIR LOG, four states from X, cells without delays
simulate = poppy sim -f $(1) --top $(2) +incdir+$(3) --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) > $(4) 2>&1
