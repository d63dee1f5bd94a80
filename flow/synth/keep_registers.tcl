# Registers that the RTL marks keep
# Yosys merges flops with equal inputs, so copies of a register made for
# distant parts of the die (the reset pipeline's halves and columns, for
# one) would end as a single flop. A (* keep *) on such a variable reaches
# only its wire, so it is copied here onto the flop that drives the wire.
setattr -set keep 1 w:* a:keep %i {%ci1:+$dff,$adff[Q]} {t:$dff} {t:$adff} %u %i
