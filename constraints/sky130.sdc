# sky130 kit settings

# Port driver
set port_driver sky130_fd_sc_hd__buf_4
set port_driver_pin X

# Macros with a typical view only
set typical_only_macros {
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_32x256_8
}
