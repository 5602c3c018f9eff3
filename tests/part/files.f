rtl/common/ase_pkg.sv
rtl/common/ase_clock_gate.sv
rtl/common/ase_sram_512x64.sv
rtl/part/ase_part_capture.sv
rtl/part/ase_part_issue.sv
rtl/part/ase_part_lane.sv
rtl/part/ase_part_packer.sv
rtl/part/ase_part_slice.sv
rtl/part/ase_part_sum.sv
rtl/part/ase_part.sv
