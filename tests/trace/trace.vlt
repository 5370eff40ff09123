`verilator_config

// each slice module is verilated and compiled once, not once for each of its eight instances
hier_block -module "rdm_slice"
hier_block -module "spec_rdm_slice"
