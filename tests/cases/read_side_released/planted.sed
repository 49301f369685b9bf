s/step_moved = half != half_previous;/step_moved = 1'b0;/
