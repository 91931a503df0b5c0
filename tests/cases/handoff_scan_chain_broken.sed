# Cut chain 16 at its scan input: the port's net loses its first load
/^    - scan_in\[16\] ( PIN scan_in\[16\] )/ s/\(( PIN scan_in\[16\] )\) ( [^)]* )/\1/
