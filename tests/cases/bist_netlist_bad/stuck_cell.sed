# Every module of the copy ends in _stuck, and bit 5 of word 200 holds 1 whatever is written
s/^module SRAM_1P_behavioral_bm_bist /module SRAM_1P_behavioral_bm_bist_stuck /
s/^\( *\)SRAM_1P_behavioral_bm_bist #/\1SRAM_1P_behavioral_bm_bist_stuck #/
s/^module \(RM_IHPSG13_1P_[0-9]*x[0-9]*_c2_bm_bist\) /module \1_stuck /
s/memory\[ADDR_MUX\] <= \((memory\[ADDR_MUX\] & ~BM_MUX) | (DIN_MUX & BM_MUX)\);/memory[ADDR_MUX] <= \1 | ((ADDR_MUX == 200) ? 32'd32 : 0);/
