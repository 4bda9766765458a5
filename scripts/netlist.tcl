# Module name and memory masters of a netlist, so that the timing scripts serve either revision

proc read_netlist {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set module ""
    regexp -line {^\s*module\s+\\?([\w$]+)} $text -> module
    set memories {}
    foreach {line master} [regexp -all -inline -line {^\s*(fakeram\w*)\s} $text] {
        lappend memories $master
    }
    return [list $module [lsort -unique $memories]]
}
