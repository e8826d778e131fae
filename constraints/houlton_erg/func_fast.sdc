# houlton_erg_fast, functional mode: the 1.15 GHz grade (ps, fF)
set ::erg_core_period 870
source constraints/houlton_erg/func.sdc
unset ::erg_core_period
