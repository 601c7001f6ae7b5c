# READ
# Loads a database, or a netlist on the kit's LEFs, for the own checks; the caller defines give_up.
proc read_design {input top} {
    if {![file exists $input]} {
        give_up "no input $input"
    }
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    suppress_message ORD 2011
    set loaded [catch {
        if {[file extension $input] eq ".odb"} {
            read_db $input
        } else {
            read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
            foreach vt {L R SL} {
                read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
            }
            read_lef $platform_dir/lef/fakeram_256x128.lef
            read_verilog $input
            link_design $top
        }
    } message]
    if {$loaded} {
        give_up "cannot read $input: $message"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        give_up "no design in $input"
    }
    return $block
}
