# one flop for every RTL register
# u_clock holds each gate request and reset request in a flop beside its gate, and
# several of these repeat state that the units also hold. The keep attribute stops
# opt_merge from folding such equal flops into one.
select -assert-min 1 t:\$*dff*
setattr -set keep 1 t:\$*dff*
