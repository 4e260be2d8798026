# fails: macros
# moves the first SRAM in the components to the die's corner, outside the core
0,/fakeram_256x64 + FIXED ( [0-9]* [0-9]* )/s//fakeram_256x64 + FIXED ( 0 0 )/
