# Memory list of the former design, kept to show that the withdrawn macro is caught
export ADDITIONAL_LEFS += $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
