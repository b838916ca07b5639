#!/bin/sh
set -e
top=$1
shift
mkdir -p build/units
exec poppy sim --top "$top" --seed 1 --threads 1 --build-threads 2 --timescale 1ns/1ps \
  --cache build/units/cache "$@"
