# the arrival handshake with a model of the core as requester, read in beforehand. From a
# power-on reset, any sequence of domain resets (hold), time-outs and commands must leave every
# answer that the requester takes equal to the number of its latest request. in_order carries
# the invariant that the induction needs, one level change in flight around the loop.
hierarchy -top sync_snapshot_handshake
proc
flatten
opt_clean
sat -tempinduct -prove ok 1 -prove in_order 1 -set-at 1 power_on 1 -maxsteps 24 -verify
