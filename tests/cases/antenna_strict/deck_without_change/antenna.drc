# a deck in which the diode test reads otherwise than the script expects
script_dir = File.expand_path(File.dirname(__FILE__))
diode_presence = evaluate_nets(gate, { 'd' => diode }, "put('has_diode', area(d) > 0.2 ? 1 : 0)")
