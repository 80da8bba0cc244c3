# Simulator command lines of the project's own checks. The check scripts
# append the file list and the plusargs.

# The kit's cell models carry zero-delay timing checks, which only report
# false violations here, so both runs leave out the specify blocks.
SCAN_SIM = poppy sim -nospecify --threads $(THREADS) --seed 1 --top ahlen_gw_scan_tb
XCHECK_SIM = poppy sim -nospecify --threads $(THREADS) --seed 1 --top ahlen_gw_xcheck_tb
