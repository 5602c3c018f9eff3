proc
flatten
opt_clean

# reg_clk flip-flops
select -set port_flops w:reg_clk %co:+[CLK] t:$*ff* %i

# outputs of flip-flops that the core reset clears asynchronously
select -set cleared w:rst_n %coe* %co:+[ARST,ALOAD,CLR,SET] t:$*ff* %i %co:+[Q] w:* %i

# reg_clk flip-flops whose data or enable reaches core_alive or a cleared output through logic alone
select -write core_alive_readers.txt w:core_alive %coe* %co:+[D,EN] @port_flops %i %co:+[Q] w:* %i
select -write reset_samplers.txt @cleared %coe* %co:+[D,EN] @port_flops %i %co:+[Q] w:* %i
