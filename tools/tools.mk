THREADS := 8

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

PNR := laypnr -threads $(THREADS) -no_init -no_splash -exit

# settings of the router beyond OpenROAD's commands, sourced by each layout stage
LAYOUT_HOOK := tools/layout_hook.tcl
export LAYOUT_HOOK

# laypnr draws no pictures, and openroad reads its layouts only as DEF
PICTURE := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -gui -exit

SIM := poppy sim
VERILATOR := verilator --binary --timing -j $(THREADS)

EQ := tools/eq.sh
EQ_TOOL := eqcheck
EQ_REF := gatesyn ref
EQ_WALL_S := 3600

# pinned for every tool that reads it
export OMP_NUM_THREADS := $(THREADS)
