s/reload <= rst_word_n \&\& pulse_captured/reload <= pulse_captured/
