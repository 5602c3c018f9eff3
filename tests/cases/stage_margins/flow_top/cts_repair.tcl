repair_timing -setup -setup_margin 0.10 -repair_tns 100 -skip_pin_swap
