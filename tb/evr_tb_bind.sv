// Memory watchers at the macros

// The watchers are bound to the macros, because a flattened copy of the design keeps the macros as
// instances but not the wrappers around them. The sign-off bench leaves this file out, since it may
// not reach inside the design, so the run bist_march needs it.
bind RM_IHPSG13_1P_512x64_c2_bm_bist evr_tb_watch_one_port u_watch (.*);
bind RM_IHPSG13_2P_512x32_c2_bm_bist evr_tb_watch_two_port u_watch (.*);
