^eco_connect {g_bank\[0\]\.u_bank/p2_lost\[[0-2]\]\$_SDFF_PP0_} D 
