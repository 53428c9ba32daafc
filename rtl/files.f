rtl/ifd_clock_gate.sv
rtl/ifd_sram_128x64.sv
rtl/ifd_sram_32x46.sv
rtl/ifd_desc_fifo.sv
rtl/ifd_ref_store.sv
rtl/ifd_src_store.sv
rtl/ifd_coef.sv
rtl/ifd_sched.sv
rtl/ifd_hpass.sv
rtl/ifd_vpass.sv
rtl/ifd_resid.sv
rtl/ifd_hadamard.sv
rtl/ifd_rate.sv
rtl/ifd_cost.sv
rtl/ifd_out_skid.sv
rtl/ifd_axi_regs.sv
rtl/cattail_ifd.sv
models/fakeregfile_128x64.sv
models/fakeregfile_32x46.sv
models/ICGx2_ASAP7_75t_R.sv
