// ============================================================================
// gate.vlt    Verilator settings of the gate-level BIST runs
// ============================================================================

`verilator_config

// The kit's flops and latches are tables that Verilator turns into blocking
// assignments. A reader tied straight to a cell's state then takes the value
// of the same edge, which collapses shift registers and the testbench's
// samples. Public outputs keep a net between the state and every reader, and
// readers of clocked logic see such a net as it was before the edge.
public_flat -module "sg13g2_*df*" -var "Q*"
public_flat -module "sg13g2_dl*"  -var "Q*"
