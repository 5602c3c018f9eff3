repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_pin_swap -max_passes 50
