// Watchers at the single-port memories only

bind RM_IHPSG13_1P_512x64_c2_bm_bist evr_tb_watch_one_port u_watch (.*);
