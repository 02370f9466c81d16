rtl/gen/csx_sched_pkg.sv
rtl/common/csx_pkg.sv
rtl/common/csx_clkmux.sv
rtl/common/csx_icg.sv
rtl/common/csx_lockup.sv
rtl/common/csx_march.sv
rtl/common/csx_sram_256x128.sv
rtl/common/csx_sram_64x28.sv
rtl/common/csx_sync.sv
rtl/part/csx_dequantizer.sv
rtl/part/csx_engine.sv
rtl/part/csx_part.sv
rtl/part/csx_quantizer.sv
rtl/part/csx_rotator.sv
rtl/part/csx_store.sv
rtl/top/csx_apb.sv
rtl/top/csx_crc32.sv
rtl/top/csx_directory.sv
rtl/top/csx_input.sv
rtl/top/csx_packer.sv
rtl/top/csx_parser.sv
rtl/top/csx_readport.sv
rtl/top/csx_regs.sv
rtl/top/csx_reset.sv
rtl/top/csx_tap.sv
rtl/top/csx_top.sv
rtl/top/csx_top_bist.sv
tb/models/fakeram_fault_pkg.sv
tb/models/fakeram_256x128.v
tb/models/fakeram7_64x28.v
tb/csx_ref_pkg.sv
tb/csx_tb.sv
