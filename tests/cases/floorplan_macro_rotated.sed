# fails: macro orientation
# turns the first SRAM in the components upside down
0,/fakeram_256x64 + FIXED (\(.*\)) N ;/s//fakeram_256x64 + FIXED (\1) S ;/
