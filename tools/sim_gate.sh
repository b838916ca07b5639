#!/bin/sh
set -e
top=$1
seed=$2
shift 2

# The kit's cell models run without their specify blocks and the SRAM models
# in their functional form, so a netlist simulates with zero delay from an
# unknown state.
exec poppy sim --top "$top" --seed "$seed" --threads 1 --build-threads 3 --timescale 1ns/1ps \
  -nospecify +define+FUNCTIONAL "$@"
