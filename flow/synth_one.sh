#!/bin/sh
# Synthesis of the top level or of one engine unit, for make synth
set -e
split=$1
top=$2
index=$3
name=$4

if [ "$name" = top ]; then
  echo "synth: top level with the units as black boxes"
  ELABORATED=$split/elaborated.il TOP=$top OUT=$split/top.json \
    yosys -q -l $split/top.log -c flow/synth_top.tcl
else
  echo "synth: unit $index, $name"
  ELABORATED=$split/elaborated.il UNIT="$name" OUT=$split/units/unit$index.json \
    yosys -q -l $split/units/unit$index.log -c flow/synth_unit.tcl
  echo "synth: unit $index done"
fi
