# ARE speed grades

# Core period and setup uncertainty of the speed grade, in ps
# ARE_GRADE in the environment names the grade, and the 1.0625 GHz grade is the default. The plan's section on the
# speed grade derives both figures, and every bound of one core period below is taken from core_period.
if {[info exists ::env(ARE_GRADE)]} {
    set core_grade $::env(ARE_GRADE)
} else {
    set core_grade standard
}
switch -- $core_grade {
    standard {
        set core_period 941
        set core_setup_uncertainty 28
    }
    fast {
        set core_period 842
        set core_setup_uncertainty 25.3
    }
    default {
        error "unknown speed grade $core_grade"
    }
}
