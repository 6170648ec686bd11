#!/bin/sh
# Arithmetic unit tests
#
# Builds the plane evaluator and point unit testbenches in Verilator and runs them on vectors that the
# reference model writes into the build folder. Give "sweep" as the first argument to add the sweep of every reciprocal fraction (about a
# minute). Run it from the repository root; the build goes to build/arith/unit.

set -e
BUILD=build/arith/unit
CASES=$BUILD/cases
mkdir -p "$CASES"

echo "writing vectors from the reference model"
python3 tests/unit/gen_plane_vectors.py --output "$CASES"
python3 tests/unit/gen_point_vectors.py --output "$CASES"

echo "building the plane evaluator testbench"
verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module plane_eval_tb -Mdir "$BUILD/plane" \
    rtl/bary_pkg.sv rtl/bary_plane_eval.sv tests/unit/plane_eval_tb.sv > "$BUILD/plane_build.log" 2>&1

echo "building the point unit testbench"
verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module point_unit_tb -Mdir "$BUILD/point" \
    rtl/bary_pkg.sv rtl/bary_plane_eval.sv rtl/bary_divide.sv rtl/bary_point_unit.sv tests/unit/point_unit_tb.sv \
    > "$BUILD/point_build.log" 2>&1

for vectors in plane_directed plane_random; do
    echo "running the plane evaluator on $vectors"
    "$BUILD/plane/Vplane_eval_tb" "+vectors=$CASES/$vectors.hex"
done

for vectors in point_directed point_random; do
    echo "running the point unit on $vectors"
    "$BUILD/point/Vpoint_unit_tb" "+vectors=$CASES/$vectors.hex"
done

if [ "$1" = "sweep" ]; then
    echo "running the point unit on every reciprocal fraction"
    "$BUILD/point/Vpoint_unit_tb" +sweep
fi
