# Move the first scan enable onto test_mode
0,/\.SCE([^)]*)/s//.SCE(test_mode)/
