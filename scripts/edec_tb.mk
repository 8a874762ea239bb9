# BENCH BUILD OPTIONS
# Read by make after Verilator's Vedec_tb.mk. The runs take a third less time at -O1 than at Verilator's
# default -Os.
OPT_FAST = -O1
OPT_SLOW = -O1
OPT_GLOBAL = -O1

# INITIAL BLOCKS
# Verilator writes the bench's initial blocks as one function that fills Vedec_tb___024root__0.cpp, 16 MB at four
# lanes. g++ takes 19 minutes over it at -O1 and under one at -O0, and the runs spend their time in the other
# files. The precompiled header is built for -O1, so this file reads its headers itself, and private keeps -O0
# off that header's build.
Vedec_tb___024root__0.o: private OPT_FAST = -O0
Vedec_tb___024root__0.o: private VK_PCH_I_FAST =
