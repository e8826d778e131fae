# houlton_erg_fast layout settings, over those of houlton_erg
