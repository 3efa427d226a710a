# Trunk layers net by net

# Hold each ruled trunk net to the clock layers
# The router's clock layer range lets a trunk net leave it for tens of microns
# where pins are crowded. Held net by net, it leaves only for pin access.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        set_net_routing -layers $::clock_layers [get_nets [$net getName]]
    }
}
