# the M3 obstruction left out, so the chip could route M3 over the block
# view: vdsp.lef
# expect: ^FAIL lef/obstructions no obstruction on M3
/^  OBS$/,/^  END$/ {
    /^    LAYER M3 ;$/,+1d
}
