# Make the top model's echo_valid arcs 1 ns slower where they lie between 2 and 3 ns
/pin("echo_valid")/,/^    }/ s/\([",]\)2\./\13./g
