# --------------------------------------------------------------------------
# sim.mk
# Event simulator command line for the testbench
# --------------------------------------------------------------------------

# Poppy compiles and runs in one call; the cache keeps the compiled design
# between the runs of one bench
SIM_NAME    := poppy
SIM_THREADS := 4
SIM_RUN      = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
               --cache $(BENCH_DIR)/sim/cache
