# spare-cell trial synthesis, included by flow/spares.mk

SYNTH_EXE ?= gatesyn
SPARE_MAP_CMD = $(SYNTH_EXE) tools/spare_map.tcl
