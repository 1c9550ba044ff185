# Names of the components of a DEF, as a dict of name to 1, with DEF's
# escapes taken out; an empty COMPONENTS section is an error
proc def_cell_names {path} {
    set names [dict create]
    set file [open $path]
    set in_components 0
    while {[gets $file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set in_components 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
            dict set names [string map {\\ {}} $name] 1
        }
    }
    close $file
    if {[dict size $names] == 0} {
        error "no components in $path"
    }
    return $names
}
