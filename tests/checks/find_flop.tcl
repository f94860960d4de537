# Flop lookup by chain list name

# Find an instance by its name as the chain list writes it, without escapes
proc find_flop {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} { return $inst }
    }
    error "find_flop: no instance $name"
}
