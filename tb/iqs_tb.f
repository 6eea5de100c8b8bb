// ----------------------------------------------------------------------------
// iqs_tb.f : testbench sources, one file a line
// ----------------------------------------------------------------------------
tb/iqs_gate_watch.sv
tb/iqs_tb.sv
tb/iqs_modem.sv
tb/iqs_frontend.sv
tb/iqs_apb_master.sv
tb/iqs_clock_monitor.sv
