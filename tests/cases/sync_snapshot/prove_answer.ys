# the answer property alone, without the loop invariant, for the planted copies: each must give a
# trace from power-on in which the requester takes a stale or cleared answer
hierarchy -top sync_snapshot_handshake
proc
flatten
opt_clean
sat -tempinduct -prove ok 1 -set-at 1 power_on 1 -maxsteps 24 -verify
