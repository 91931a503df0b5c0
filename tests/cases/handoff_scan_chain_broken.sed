# Move one BIST flop's scan input onto the net of another chain's flop
/^    - _00001_ (/ s/ ( u_bist_controller\.second\$_DFFE_PP0P_ SCD )//
/^    - net1315 (/ s/ + USE SIGNAL$/ ( u_bist_controller.second$_DFFE_PP0P_ SCD ) + USE SIGNAL/
