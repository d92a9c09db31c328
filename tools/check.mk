# the simulator in four states, for the project's own checks: {files} is a file list, {top} the
# testbench and {work} a build folder
CHECK_SIM := poppy sim -f {files} --top {top} --cache {work} --threads 2 --build-threads 2 --timescale 1ns/1ps
CHECK_GATE_SIM := $(CHECK_SIM) -nospecify
