# Layout names of the trial's cells and pins

# The layout escapes the brackets of a flattened name.
proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc trial_inst {name} {
    set inst [[ord::get_db_block] findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $inst
}

proc trial_iterm {inst_name pin_name} {
    set iterm [[trial_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "no pin $pin_name on $inst_name"
    }
    return $iterm
}
