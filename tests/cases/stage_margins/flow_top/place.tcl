puts $band [format "setup_slack_ns %.3f\nband_ns -0.42" $setup_slack]
