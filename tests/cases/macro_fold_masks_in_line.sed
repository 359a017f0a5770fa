# One-port fold with the write masks on bit k instead of bit (k + 7) mod 64
# file: rtl/sram_1p_256x64.sv
# expect: MISMATCH 1P rdata, fold
# Drop the offset of seven bits
s/bypass\[(i + 7) % 64\] = bypass\[(i + 7) % 64\] ^ request\.bm\[i\]/bypass[i] = bypass[i] ^ request.bm[i]/
