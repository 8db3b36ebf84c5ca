`verilator_config

// NETLIST TOP
public_flat_rd -module "mirabilite_top" -var "pll_*_lock"
public_flat_rd -module "mirabilite_top" -var "rst_*"
