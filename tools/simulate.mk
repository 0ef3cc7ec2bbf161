SIM_THREADS := 4

# $(call simulate,TOP,FILES,OUT_DIR,PASS_LINE)
# The simulator exits 1 on $error. The bench's last line must also be its pass line, so a run that stops
# early without an error still fails.
simulate = $(SIM) sim $(2) -I $(3) --top $(1) --seed 1 -nospecify --threads $(SIM_THREADS) \
    --build-threads $(SIM_THREADS) > $(3)/sim.log 2>&1 && grep -v '^poppy: warning' $(3)/sim.log | tail -1 | grep -qx '$(4)' \
    || { grep -v 'ifnone' $(3)/sim.log | tail -30; exit 1; }
