rtl/common/ase_pkg.sv
rtl/common/ase_clock_gate.sv
rtl/common/ase_sram_64x64.sv
rtl/top/ase_booth_digits.sv
rtl/top/ase_carry_save_sum.sv
rtl/top/ase_product_sum.sv
rtl/top/ase_square.sv
rtl/top/ase_envelope.sv
rtl/top/ase_peak.sv
rtl/top/ase_column_ring.sv
rtl/top/ase_median.sv
rtl/top/ase_serial_multiplier.sv
rtl/top/ase_serial_divider.sv
rtl/top/ase_serial_root.sv
rtl/top/ase_spline.sv
rtl/top/ase_normals.sv
rtl/top/ase_stream.sv
rtl/top/ase_post.sv
