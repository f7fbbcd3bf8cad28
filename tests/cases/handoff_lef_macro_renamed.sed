s/^MACRO habanera_mcs$/MACRO habanera_mcs_top/
