# IHP SG13G2 kit settings

# Port driver
set port_driver sg13g2_buf_4
set port_driver_pin X

# Macros with a typical view only
set typical_only_macros {}
