# read_pointer and out_buffer against the read side of release 2.1 with the changed cases assumed
# away, read in beforehand with word_timing and the address memory of tests/cases/read_pointer.
# The falling-edge capture of word_timing is turned into a rising-edge flop to give sat a single
# clock. Three reset cycles flush the pulse pipeline, after which the position and tx_word must
# agree on every word. The step also carries the finishing and position-valid flops and the
# coupling of the two holds, which the induction needs and which hold in every reachable state.
hierarchy -top read_side_released_miter
proc
chformal -lower
flatten
opt_clean
select -assert-count 1 t:$dff r:CLK_POLARITY=0 %i
setparam -set CLK_POLARITY 1 t:$dff r:CLK_POLARITY=0 %i
select -assert-none t:$dff r:CLK_POLARITY=0 %i
sat -tempinduct -set-assumes -prove same 1 -prove count_in_range 1 -prove coupled 1 -prove partition.current.finishing partition.released.read_finishing -prove partition.current.position_valid partition.released.position_valid -seq 4 -set-at 1 rst_word_n 0 -set-at 2 rst_word_n 0 -set-at 3 rst_word_n 0 -maxsteps 12 -verify
