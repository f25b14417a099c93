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

    # LEF with each input pin's gate area, summed over the transistors that
    # the pin reaches in the kit's SPICE netlist, since the kit's LEF has no
    # antenna figures and antenna repair would otherwise leave its nets alone
    python3 flow/sram_antenna.py "$kit/spice/$macro.spice" "$macro" > "$out/$macro.gate_area"
    awk 'NR == FNR { area[$1] = $2; next }
         { print }
         $1 == "PIN" { pin = $2 }
         /DIRECTION INPUT ;/ { if (!(pin in area)) { print "no gate area for " pin > "/dev/stderr"; exit 1 }
                               print "      ANTENNAGATEAREA " area[pin] " ;" }' \
        "$out/$macro.gate_area" "$kit/lef/$macro.lef" > "$out/$macro.lef"
done
