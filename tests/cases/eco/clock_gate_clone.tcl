eco_connect {g_bank[0].u_bank/g_entry[1].u_data_gate/u_icg_leaf_1} ENA {g_bank[0].u_bank/allocate[1]}
