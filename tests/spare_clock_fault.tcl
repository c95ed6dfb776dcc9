# Deliberate fault for the floorplan check: one spare flop's clock pin moves from its tie onto the
# partition's core_clk net.
read_db $::env(INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_*_SDFHx1_* [$inst getName]]} {
        set clock [$inst findITerm CLK]
        [$clock getNet] setDoNotTouch 0
        $clock disconnect
        $clock connect [[$block findBTerm core_clk] getNet]
        puts "[$inst getName]/CLK on core_clk"
        break
    }
}
write_db $::env(OUTPUT)
