`verilator_config

// TOP LEVEL
public_flat_rd -module "mirabilite_top" -var "clk_*"
public_flat_rd -module "mirabilite_top" -var "sclk_*"
public_flat_rd -module "mirabilite_top" -var "rst_*"
public_flat_rd -module "mirabilite_top" -var "pll_*_lock"

// SOLVER CORE
public_flat_rd -module "solver_core" -var "step_*"
public_flat_rd -module "solver_core" -var "vbus_*"
public_flat_rd -module "solver_core" -var "load_*"
public_flat_rd -module "solver_core" -var "standby_*"
public_flat_rd -module "solver_core" -var "bank_flip"
public_flat_rd -module "solver_core" -var "coef_we"
public_flat_rd -module "solver_core" -var "engine_done"
public_flat_rd -module "solver_core" -var "fault_latched"
public_flat_rd -module "solver_core" -var "rx_link_up"
public_flat_rd -module "solver_core" -var "hb_ok"
public_flat_rd -module "solver_core" -var "reg_*"
public_flat_rd -module "solver_core" -var "dout"

// ENGINES AND I/O STAGES
public_flat_rd -module "engine_array" -var "ibus_*"
public_flat_rd -module "engine_array" -var "overrun"
public_flat_rd -module "io_demod" -var "sample_*"
public_flat_rd -module "io_demod" -var "step_*"
public_flat_rd -module "io_out_stage" -var "sample_*"
public_flat_rd -module "io_out_stage" -var "step_*"
public_flat_rd -module "io_out_stage" -var "frame_request"

// SDRAM
public_flat_rd -module "sdram_subsystem" -var "library_valid"
public_flat_rd -module "sdram_subsystem" -var "load_error"
