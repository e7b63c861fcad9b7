// ------------------------------------------------------------------
// scan_shift.vlt  Verilator settings of the scan shift simulation
// ------------------------------------------------------------------
`verilator_config

// one copy of the slice's model for all eight instances
no_inline -module "hiz_slice"

// the simulation drives only the clock, reset and scan ports
lint_off -rule PINMISSING
