# Bad top floorplan for the floorplan check: the pin of echo_valid is moved north to
# y = 1,300 um, beside the partition rows and out of the spine. Applied to the placed
# top DEF, the check must fail its pin_spine item.
/^ *- echo_valid + NET echo_valid /,/PLACED/s/PLACED ( \([0-9]*\) [0-9]* )/PLACED ( \1 1300000 )/
