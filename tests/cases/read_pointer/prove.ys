# read_pointer and out_buffer against the reference read side, read in beforehand with the miter,
# word_timing and the address memory. The falling-edge capture of word_timing is turned into a
# rising-edge flop to give sat a single clock. Three reset cycles flush the pulse pipeline, after
# which the position, the holding flag and tx_word must agree on every word. The step also carries
# the finishing and position-valid flops of both sides of each pair, the count range and the rule
# that a side never holds while it finishes a frame, which the induction needs and which hold in
# every reachable state.
hierarchy -top read_pointer_miter
proc
flatten
opt_clean
select -assert-count 1 t:$dff r:CLK_POLARITY=0 %i
setparam -set CLK_POLARITY 1 t:$dff r:CLK_POLARITY=0 %i
select -assert-none t:$dff r:CLK_POLARITY=0 %i
sat -tempinduct -prove same 1 -prove count_in_range 1 -prove never_both 1 -prove partition.current.finishing partition.reference.read_finishing -prove partition.current.position_valid partition.reference.position_valid -prove early.current.finishing early.reference.read_finishing -prove early.current.position_valid early.reference.position_valid -seq 4 -set-at 1 rst_word_n 0 -set-at 2 rst_word_n 0 -set-at 3 rst_word_n 0 -maxsteps 12 -verify
