#!/bin/bash
# ----------------------------------------------------------------------------
# module_equiv.sh
# Proves one module of the final drop equal to the base's, register for
# register
# ----------------------------------------------------------------------------
#
# module_equiv.sh MODULE GOLD.sv GATE.sv WORK_DIR
#
# Both texts are read by Yosys's SystemVerilog front end, their registers
# are matched by name, and every matched output and register input is
# proved equal (equiv_simple, then equiv_induct). The script exits 0 only
# when Yosys reports every $equiv cell proven; a read error, a time-out or
# an unproven cell fails it.

set -u
module=$1
gold=$2
gate=$3
work=$4

mkdir -p "$work"
sed "s/^module $module\\b/module gold/" "$gold" > "$work/gold.sv" || exit 1
sed "s/^module $module\\b/module gate/" "$gate" > "$work/gate.sv" || exit 1
cat > "$work/equiv.ys" <<YOSYS
read_slang $work/gold.sv $work/gate.sv --top gold --top gate
proc
opt_clean
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -undef
equiv_induct -undef
equiv_status -assert
YOSYS
if ! timeout 900 yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1; then
    echo "FAIL  $module: not proven equal (see $work/equiv.log)"
    exit 1
fi
if ! grep -q "Equivalence successfully proven" "$work/equiv.log"; then
    echo "FAIL  $module: no proof in $work/equiv.log"
    exit 1
fi
echo "pass  $module: $(grep -o 'Of those cells [0-9]* are proven and [0-9]* are unproven' "$work/equiv.log")"
