#!/bin/sh
# The miter in $MITER swept by ABC's SAT sweeping (every output that is proved constant zero becomes one), written
# to $SWEPT. Called by flow/eco_prove.py.
set -e
exec yosys-abc -c "read_blif $MITER; strash; &get -n; &fraig -v; &put; write_blif $SWEPT"
