# word_timing against the released module, read in beforehand with the miter. the falling-edge capture of the pulse is the same
# flop in both, so it is turned into a rising-edge flop in both to give sat a single clock. three
# reset cycles flush the pulse pipeline, after which every output must agree on every cycle
hierarchy -top word_timing_miter
proc
flatten
opt_clean
select -assert-count 2 t:$dff r:CLK_POLARITY=0 %i
setparam -set CLK_POLARITY 1 t:$dff r:CLK_POLARITY=0 %i
select -assert-none t:$dff r:CLK_POLARITY=0 %i
sat -tempinduct -prove same 1 -seq 4 -set-at 1 rst_word_n 0 -set-at 2 rst_word_n 0 -set-at 3 rst_word_n 0 -maxsteps 12 -verify
