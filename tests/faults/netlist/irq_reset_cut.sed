# the interrupt register loads its own output, so the reset term of its D path is gone and irq keeps its unknown start value
# expect: control output unknown: .* irq x
/irq\$_SDFF_PP0_ /,/;/ s/\.D([^)]*)/.D(irq)/
