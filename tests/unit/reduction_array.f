rtl/scan_pkg.sv
rtl/clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/float_adder.sv
rtl/reduction_lane.sv
rtl/reduction_array.sv
tests/unit/reduction_array_tb.sv
