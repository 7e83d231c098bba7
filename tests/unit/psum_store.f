rtl/scan_pkg.sv
rtl/clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/float_adder.sv
rtl/reduction_lane.sv
rtl/reduction_array.sv
tb/models/fakeram_256x128.sv
rtl/sram_256x128.sv
rtl/psum_bank.sv
rtl/psum_store.sv
tests/unit/psum_store_tb.sv
