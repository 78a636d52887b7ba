# SPEED GRADES
# Core period, its setup uncertainty and the bound on crossings and asynchronous inputs, in ps.
# GRADE in the environment names the grade. Releases 1.0 and 1.1 are the 800 MHz grade, which is
# also the one taken when GRADE is not set.
set grades {
    800m {core_period 1250 core_setup_uncertainty 37.5 crossing_bound 1250}
    1g   {core_period 1000 core_setup_uncertainty 30   crossing_bound 1000}
}
set grade 800m
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}
if {![dict exists $grades $grade]} {
    error "constraints: no speed grade $grade"
}
set core_period [dict get $grades $grade core_period]
set core_setup_uncertainty [dict get $grades $grade core_setup_uncertainty]
set crossing_bound [dict get $grades $grade crossing_bound]
