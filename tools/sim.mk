# the simulator, compiling and running in one step:
# $(call SIM_RUN,file list,top,seed,cache folder,module started from a random state)
SIM_RUN = poppy sim -f $(1) --top $(2) --seed $(3) --threads 2 --build-threads 2 --timescale 1ns/1ps \
  --cache $(4) --two-state=random:$(3) --two-state-module $(5)
