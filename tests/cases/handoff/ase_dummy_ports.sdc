set_load 0.015 [all_outputs]
