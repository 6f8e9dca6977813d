set top cse
set threads 4

# synthesis
set clock_period 1000
set synth_vt L
set flop_vt L
set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# floorplan
set utilisation 0.53
set aspect 1.5
# core of the frozen outline
set core_width 199.206
set core_height 132.570
set halo 2.16
set shadow_channel 8.0
set west_layers {M4 M6}
set north_layer M5
set min_layer M2
set max_layer M7

# placement
set place_density 0.62
set max_fanout 24
set max_placed_utilisation 0.63
set repair_vts {L SL}
set max_slvt_share 0.28
set rx_chains 2
set cfg_chains 1
set chains 16
