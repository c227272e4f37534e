bench-3: the late change's bench, STATUS bit 8's held notice and review rows R16 and R17
========================================================================================

The late change's bench reached the path in which a second split-read error arrives while
STATUS.RD_SPLIT_ERR is held, but only a window check watched it, so a lost second set would have
gone unseen. Review rows R16 and R17 had no run of their own.

Changes to the bench (patches in `eco/tb`):

- The model predicts the second set. Two rising edges of the synchronized notice lie more than
  4 bus_clk and 2 fabric_clk cycles apart, since the notice and its echo each pass two flops
  both ways between them. Where the two STATUS reads before a clear show 0 then 1, and the clear
  falls inside that gap while nothing else can set or clear the bit, the model owes a set, and
  every later STATUS read must show 1. `split_status` gained 24 rounds of an 8-beat read with
  SLVERR and a 3-beat read with DECERR returned back to back, with the clear moved through
  fabric-cycle offsets 3 to 6. The rule applied in 10 of the 24 rounds at seed 13, and the run
  fails if it never applies.
- R16: `split_errors` (seed 12) starts with a 12-beat read at 0x0F8, second burst returned
  first and all OKAY, then SLVERR on the first beat only. The last beat's RD_RESP must be SLVERR
  and RD_SPLIT_ERR must be set.
- R17: `split_status` (seed 13) returns beats 0 to 7 of the same read first, with SLVERR on beat
  0, clears RD_ERR and reads it back as 0, then returns beats 8 to 11; RD_ERR and RD_SPLIT_ERR
  must both read 1.

Sign-off command on the changed design, `--only bench,coverage,mutants -j 6`, on the patched
RTL and bench of this commit::

  PASS  coverage     3 of 3 items passed, 156 s      (lines 791 of 791, branches 350 of 350)
  PASS  bench        16 of 16 items passed, 159 s
  PASS  mutants      2 of 2 items passed, 798 s      (all 29 of 30, control 19 of 20)
  figures: bench_read_rate_pct=100 bench_write_rate_pct=100 bench_reads_outstanding_max=64
           bench_window_start_ns=1411.7 bench_window_end_ns=9603.7

The mutant scores and the workload's figures equal those before the change. The survivors are
the frozen design's two (mutants 0 and 90).

Failing cases (`make eco-notice-bad`, `make eco-review-bad`): each patches a copy of the
changed RTL with a deliberate bug from `tests/cases`, builds the bench with Verilator and runs
the named run, which must fail with the expected message::

  ERROR at 4784.680 ns: STATUS.RD_SPLIT_ERR is 0 on the AHB-Lite port between 4778.580 and
    4780.580 ns, the model allows only 1
  eco-notice-bad: '+test=split_status +seed=13' failed with tests/cases/eco_notice_drop.patch, as expected
  ERROR at 272.996 ns: fabric rdata: beat 11 RD_RESP 0, expected 2, the worst RRESP of a split
    read of 12 beats
  eco-review-bad-worst: '+test=split_errors +seed=12' failed with tests/cases/eco_last_own_resp.patch, as expected
  ERROR at 10544.580 ns: STATUS 180 after a split read whose last beat carries SLVERR from its
    first, with RD_ERR cleared in between: RD_ERR and RD_SPLIT_ERR must be 1
  eco-review-bad-rd-err: '+test=split_status +seed=13' failed with tests/cases/eco_rd_err_own_resp.patch, as expected

`eco_notice_drop.patch` drops an error that arrives while a notice handshake is open,
`eco_last_own_resp.patch` lets the last beat leave with its own RRESP (the frozen behaviour),
and `eco_rd_err_own_resp.patch` sets RD_ERR from each beat's own RRESP. A case whose patch
changes nothing fails (seen once with an empty patch).

Not done: the R16 bad copy takes only the form in which the last beat leaves with its own
RRESP; the form in which the worst response is lost when a table entry is freed early was not
built. The R17 bad copy widens the read-data FIFO word to carry each beat's own RRESP. Whether
the held-notice rule applies depends on the phase of the two clocks, so other seeds and clock
periods may reach it in fewer rounds.
