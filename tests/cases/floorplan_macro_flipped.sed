# Turn the u_coef_ram0 macro from N to FS in a copy of the placed DEF
s/^\( *- u_core\.u_solver\.u_coef_ram0\.g_512x64\.u_macro RM_IHPSG13_1P_[0-9x]*_c2_bm_bist .*\) N ;$/\1 FS ;/
