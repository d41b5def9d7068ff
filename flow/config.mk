# design
export DESIGN = vc_cluster
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export FLOW_DIR = build/flow
export VIEWS_DIR = build/views
export CLOCK_PORTS = clk ring_clk

# synthesis
export CLOCK_PERIOD_PS = 1111
export SYNTH_VT = L R SL
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
export ABC_LOAD_FF = 3.898
export TIE_HIGH = TIEHIx1_ASAP7_75t_L H
export TIE_LOW = TIELOx1_ASAP7_75t_L L
export SLVT_MAX_PCT = 35

# floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT = 1.2
export CORE_MIN_WIDTH = 174
export CORE_MARGIN = 2.16
export SRF_MACRO = fakeram_256x64
export SCRATCHPAD_MACRO = fakeram7_256x32
export SRF_CHANNEL = 9
export SRF_END_MARGIN = 2
export MACRO_HALO = 2
export PINS_NORTH = seq_* clk rst_n
export PINS_EAST = xch_*
export PINS_SOUTH = link_*
export PINS_WEST = ring_* scan_*
export PIN_LAYER_NORTH = M5
export PIN_LAYER_EAST = M4
export PIN_LAYER_SOUTH = M5
export PIN_LAYER_WEST = M6
export PIN_PITCH = 0.48
export REGION_IR_MIN_DEPTH = 12
export REGION_EXCHANGE_MIN_DEPTH = 10
export REGION_STREAM_MIN_DEPTH = 16
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# power grid
export GRID_TOP_LAYER = M9

# placement
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7
export PLACE_DENSITY = 0.62
# a guide member that global placement left farther than this from its guide goes back to its anchor
export GUIDE_RETURN_UM = 30
export SCAN_CLOCK_CHAINS = 8
export SCAN_SYNC_FIRST_STAGE = vc_sync.stage1 vc_reset_sync.stage1_n
# extracted slew came out up to 1.6% over the Liberty limit where the estimates had met it exactly
export SLEW_MARGIN_PCT = 10
export CAP_MARGIN_PCT = 10
# the upper bands hold no flops near the west edge, so their chains end about 35 um inside it
export SCAN_OUT_MAX_DISTANCE = 40
# without a cell named, buffer_ports takes the weak HB3xp67 delay cell
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export UTILIZATION_MIN = 50
export UTILIZATION_MAX = 60
# spare clusters for metal-only changes, one near each point of a square grid over the core
export SPARE_PITCH_UM = 28
# one cluster's kit cells and counts, besides its TIE_LOW cell, which ties every input
export SPARE_CELLS = NAND2x1:3 NOR2x1:3 INVx1:3 AOI21x1:2 OAI21x1:2 AO22x1:2 XOR2x2:1 XNOR2x2:1 BUFx2:2 BUFx4f:1 TIEHIx1:1
# the spares' flavour, which a metal-only change cannot swap
export SPARE_VT = L
# the stage stops when a cell lies farther than this from every cluster, centre to centre along x and y; cells in
# the gaps beside the outer SRAMs lie 32 to 35 um from the nearest window clear of the macros
export SPARE_MAX_DISTANCE_UM = 36

# clock tree and timing repair
export REPAIR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7*
export SRAM_CLOCK_PIN = clk
export CTS_BUFFERS = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_ARGS = -distance_between_buffers 25
# a branch load farther than this from its driver gets a repeater: over 1.5 times the tree's own buffer spacing
export CTS_REPEAT_DISTANCE_UM = 40
# a register farther than this from the middle of its leaf's registers moves to a nearer leaf
export CTS_FAR_SINK_UM = 40
export SRAM_CLOCK_ADVANCE_PS = 30
# um beyond which a far net costs an SRAM clock pin as much as a ps of arrival
export SRAM_CLOCK_RADIUS = 30
# global-route parasitics read setup about 37 ps worse than placement's after the tree, and repair there runs
# single-threaded for most of an hour (runs/global-route.rst): the repair after the tree aims that much higher
export CTS_SETUP_MARGIN_PS = 40
# extracted hold read 5 ps worse at FF and 9 ps worse at SS than the global-route estimates; at 18 ps the repair
# put 6,188 buffers on shift paths within clock-gate groups, against 323 at 12 ps (runs/hold.rst)
export HOLD_MARGIN_PS = 12
# the global-route repair's targets, from the largest residual of the fitted estimate against the extraction on
# the pass of 1a913bf (doc/margins.rst): setup read up to 39.5 ps better on endpoints within 60 ps of failing,
# to which the ECO's own setup margin is added; hold up to 11.6 ps better on endpoints within 30 ps at FF; and
# slew up to 1.469 times lower on pins over 150 ps (the 1.1 scratch run)
export ROUTE_SETUP_MARGIN_PS = 45
export ROUTE_HOLD_MARGIN_PS = 12
export ROUTE_SLEW_MARGIN_PCT = 32

# routing
export ROUTE_LAYER_ADJUSTMENT = 0.25
# M2 to M4 are kept emptier, so that fewer wires crowd the pin-access layers: on the tree's database the global
# route then put 40% less wire on M2 and 19% less on M3, for 1.2% more wire and no overflow (runs/global-route.rst)
export ROUTE_LAYER_EXTRA_ADJUSTMENT = M2 0.6 M3 0.5 M4 0.35
export ROUTE_MAX_SETUP_MISS_PS = 30
# layer, resistance (kohm/um) and capacitance (fF/um) of each signal layer for the global-route estimate,
# fitted by least squares to the extraction of 33,166 routed signal nets (scripts/rc_correlation.py on the pass
# of 1a913bf, runs/correlation.rst); they replace the platform's values and one capacitance factor, which made
# long upper-layer nets read up to 19% light and gave the slew misses (doc/margins.rst); one line, since
# scripts/check_floorplan.py reads this file line by line
export ROUTE_LAYER_RC = M2 0.03021 0.1431 M3 0.03144 0.1309 M4 0.01768 0.1750 M5 0.01845 0.1648 M6 0.01121 0.1797 M7 0.01189 0.1623
# fourteen of the fifteen cores: the detailed route is the longest stage and runs with nothing beside it, one core
# left for the session; a fixed count, so that a rerun routes the same
export ROUTE_THREADS = 14
# a clean run converges in well under twenty rounds, and more only burn the hour
export ROUTE_END_ITERATION = 20

# ECO on the routed database, with a setup margin that leaves room for sign-off's own extraction
export ECO_SETUP_MARGIN_PS = 5
# at 5 ps, 541 endpoints fell under the margin and their route ran out of memory; at 0 ps the 11 misses routed
# clean in minutes (runs/eco.rst)
export ECO_HOLD_MARGIN_PS = 0
# a BUFx2 adds about 12 ps at FF and 20 ps at SS on a short net
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_HOLD_SETUP_ROOM_PS = 30
# 1 or 0: a second round would read estimates on the new nets, and found nothing more after the first
# (runs/eco.rst)
export ECO_HOLD_ROUNDS = 1
# off: on the pass of 1a913bf the repair's new buffer at (137, 66) um could reach its pin only across two held
# M2 wires, and three routing passes left the shorts (runs/eco.rst)
export ECO_SLEW_REPAIR = 0
# 1 or 0: a driver whose net misses its slew limit after routing is swapped to the next faster flavour of the same
# footprint (R to L, L to SL), which keeps every wire; the 1.1 pass left one pin 1.3 ps over at SS (runs/eco.rst)
export ECO_SLEW_SWAP = 1

# finishing
# the filler takes the implant of its neighbours, so each threshold voltage needs its own
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
