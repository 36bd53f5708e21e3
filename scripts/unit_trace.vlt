`verilator_config
// ---------------------------------------------------------------------------
// unit_trace.vlt : trace settings of the unit activity run
// ---------------------------------------------------------------------------

// Tracing the testbench's own variables stops Verilator 5.046 with an
// internal error (V3Localize), so the testbench and cell models are left out.
tracing_off -file "*/link_trainer_tb.sv"
tracing_off -file "*/unit_trace.sv"
tracing_off -file "*/cell_models.sv"

// Modules used once are otherwise merged into the testbench and lose
// their trace with it.
no_inline -module "link_trainer"
no_inline -module "trainer"
no_inline -module "crossbar"
no_inline -module "pivot"
