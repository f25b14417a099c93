#!/bin/sh
# ---------------------------------------------------------------------------
# sram_views.sh    run-time copies of the SRAM views
# ---------------------------------------------------------------------------
set -eu

kit="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros"
out="${1:-build/flow/views}"
mkdir -p "$out"

for macro in sky130_sram_2kbyte_1rw1r_32x512_8 \
             sky130_sram_1kbyte_1rw1r_32x256_8 \
             sky130_sram_1kbyte_1rw1r_8x1024_8; do

    # Liberty with the library's default 0.5 ns in place of the 0.04 ns
    # limit on the address and mask pins, which no kit cell meets
    sed 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' \
        "$kit/lib/${macro}_TT_1p8V_25C.lib" > "$out/${macro}_TT_1p8V_25C.lib"

    # LEF with antenna gate area on every input pin, so that antenna repair
    # protects the macro pins as it does a cell's
    awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' \
        "$kit/lef/$macro.lef" > "$out/$macro.lef"
done
