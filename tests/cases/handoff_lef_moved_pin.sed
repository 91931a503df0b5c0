# Move the first echo output pin of the top's LEF 1000 um north
/^  PIN echo_data\[0\]$/,/^  END echo_data\[0\]$/ s/^\( *RECT  [0-9.]* \)\([0-9.]*\) \([0-9.]*\) \([0-9.]*\) ;/\11\2 \3 1\4 ;/
