include = ["signoff/lane_tile.limits.toml", "signoff/lane_tile.common.toml"]
design = "designs/lane_tile_eco.json"

[files]
synth = "build/lane_tile_eco/synth/lane_tile.v"
def = "build/lane_tile_eco/final.def"
gds = "build/lane_tile_eco/final.gds"

# the change after release 1.0, made on the routed 1.0 tile: the outline, the pins and every
# cell that the patch leaves alone stay where they were
[frozen]
start = "build/lane_tile/12_finish.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is an engineering change order on the signed-off 1.0 tile, whose abstract the top keeps; the exceptions are the 114 gates of the old next-state logic of the changed registers that the change order sweeps once nothing reads them (reports/eco.removed.rpt of make eco), and the eight new CTLE_LIMIT registers, which join the clock tree as sinks of the leaf nets beside them"
except = [
    "u_lane_regs.code_m*",
    "_18377_", "_24611_", "_24702_", "_24703_", "_24729_", "_24730_", "_24731_", "_24733_", "_24734_", "_24736_",
    "_24737_", "_24739_", "_24741_", "_24742_", "_24743_", "_24744_", "_24745_", "_24746_", "_24748_", "_24749_",
    "_24750_", "_24751_", "_24757_", "_24759_", "_24760_", "_24761_", "_24762_", "_24763_", "_24764_", "_25200_",
    "_25201_", "_25229_", "_25230_", "_25247_", "_25248_", "_25250_", "_25251_", "_25252_", "_25254_", "_25255_",
    "_25256_", "_25257_", "_25258_", "_25259_", "_25260_", "_25261_", "_25262_", "_25263_", "_25264_", "_25265_",
    "_25266_", "_25267_", "_25268_", "_25269_", "_25270_", "_25271_", "_25272_", "_25273_", "_25274_", "_25275_",
    "_25276_", "_25277_", "_25278_", "_25279_", "_25280_", "_25281_", "_25282_", "_25283_", "_25284_", "_25285_",
    "_25286_", "_25287_", "_25288_", "_25289_", "_25290_", "_25291_", "_25292_", "_25293_", "_25294_", "_25295_",
    "_25296_", "_25297_", "_25298_", "_25299_", "_25330_", "_25331_", "_25337_", "_25341_", "_25345_", "_25346_",
    "_25347_", "_25348_", "_25349_", "_25351_", "_25352_", "_25353_", "_25354_", "_25355_", "_25356_", "_25357_",
    "_25359_", "_25360_", "_25361_", "_25362_", "_25363_", "_25364_", "_25365_", "_25366_", "_25368_", "_25369_",
    "_25370_", "_25371_", "_25372_", "rebuffer2120",
]

# targets from the patch before routing: 192 cells (170 cone cells, 14 inverters, 8 registers)
# with room for repair buffers; 475 nets with changed pins, which the router's rip-up around
# them takes to about 2,240 in the crowded rows near y = 76 um
[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "cells_removed"
max = 130

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500
