# tree
# Clock wires are estimated on M5, in the middle of the layers that the
# router gives them (M4 to M7), instead of the platform's 51 ohm/um.
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_cluster_size 20
set clock_cluster_diameter 40

# macros
set macro_clock_buffer BUFx24_ASAP7_75t_SL

# read lanes
set rx_root_buffer BUFx24_ASAP7_75t_SL
set rx_capture_buffer BUFx12_ASAP7_75t_SL
set rx_gate ICGx4_ASAP7_75t_SL
set rx_entry_buffer BUFx12_ASAP7_75t_SL

# transmit lanes
set lane_buffer BUFx24_ASAP7_75t_L
set device_buffer BUFx12_ASAP7_75t_L
set feedback_buffer BUFx2_ASAP7_75t_L

# repair
set setup_margin 0
set hold_margin 10
