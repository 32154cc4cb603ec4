# The layout tool streams the routed database itself, vias included, with the kit's cell layouts. The kit has no
# layout for either macro, so both stay empty cells, as its stock flow leaves them.
set platform /opt/orfs/flow/platforms/asap7
read_db $::env(VIEW_ODB)
set cells [lmap vt {R L SL} { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
write_gds -tech $platform/KLayout/asap7.lyt -cells $cells -allow_empty {^(fakeram_256x64|fakeregfile_128x64)$} \
    $::env(VIEW_DIR)/fault_injector.gds
