# mode scan_shift at speed grade 1125 (rate A at 1.125 GHz); every other constraint is the base grade's
set speed_grade 1125
source [file join [file dirname [info script]] scan_shift.sdc]
unset speed_grade
