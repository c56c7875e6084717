# the M9 power pin left out of the abstract
# view: vdsp.lef
# expect: ^FAIL lef/supply no power pin VDD
/^  PIN VDD$/,/^  END VDD$/d
