# GALLEY-FRC flow settings

export DESIGN_NAME := galley_frc
export MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# Kit views, slow corner for synthesis and placement
export KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
export MACRO_SLOW_LIBS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
export LAYER_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Fast corner, for hold from the clock tree on
export FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_FAST_LIBS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# Synthesis
export ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_area.script
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export TIE_HI := sg13g2_tiehi L_HI
export TIE_LO := sg13g2_tielo L_LO

# Constraints
export FLOW_SDC := constraints/flow.sdc
export SCAN_SDC := constraints/scan.sdc
export MODE_SDCS := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/bist.sdc
export REPORT_MODES := func bist

# Floorplan, pins, grid, placement and clock tree
export SETTINGS := flow/galley_frc/settings.tcl
export FLOORPLAN_TCL := flow/galley_frc/floorplan.tcl
export IO_TCL := flow/galley_frc/io.tcl
export PDN_TCL := flow/galley_frc/pdn.tcl
export CLOCK_TCL := flow/galley_frc/clock.tcl
export ECO_TCL := flow/galley_frc/eco.tcl

# Extraction and streaming
export RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
export KLAYOUT_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
export LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
export GDS_FILES := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
# The SRAMs' LEFs name bit-cell views that their GDS leaves empty
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
