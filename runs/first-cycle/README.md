<!-- ======================================================================
     README.md : run record of the transfers in the first cycle after a reset
     ====================================================================== -->

# Records and SDRAM Requests in the First Cycle after a Reset: Run Record

## 1 Runs

The runs below were made with Verilator 5.046 and g++ on f7c97a5, three jobs at a time.
The RTL is that of 22cbafc, unchanged.

| Command | Result | Time |
|---|---|---|
| `make top-tb` | 19 cases, 727 passed, 0 failed, reset-proc-first-s13 a known miss | 14 min 51 s |
| `make top-tb-frontend` | 125 passed, 0 failed | 3 min 34 s |
| `make top-tb-first-break` | 3 passed, 0 failed | 1 min 54 s |
| `make top-tb-first-break` without `+first_plant` | 0 passed, 3 failed | 2 min |
| `make top-lint`, `make docs-check` | 7 and 8 passed, 0 failed | |
| `make mem-test-sdram-model` | 22 passed, 0 failed | |

## 2 Placing the transfers

With `+first_transfer` the testbench holds an idx, proc or mem reset past its set end, by
forcing the request of its reset generator, until a release that ends it on the next
record of the index bus. The idx reset ends so that the record's first byte is on the
pins in the first idx cycle after the reset. A proc or mem reset flushes the stamp FIFO
or the record FIFO, whose write side in the idx domain takes again at the second idx
edge after the read side leaves its flush. That edge is predicted from the mean periods
of the two clocks, and the reset is released where the record's stamp (proc) or its
start (mem) falls in the first cycle that the write side takes. A prefetch request of an
idle carrier is driven at the mem side of its crossing so that it arrives in the first
mem cycle after a mem reset, with the symbol of a row written whole and valid before the
reset. The carriers send a request only while the controller serves, so no request of
their own can come that early.

The position of every transfer is measured, not assumed, and the table below gives it.

| Case | Transfer | Cycle after the end | Outcome |
|---|---|---|---|
| reset-idx-s14 | Record of carrier 3, symbol 325 | idx cycle 1 | Stamped, delivered and written once, stored invalid (flags 0x3A), first of the eight records of the relock |
| reset-mem-s12 | Record of carrier 1, symbol 321 | idx cycle 1 of the record FIFO | Delivered once, the first row written after the reset, once and valid (flags 0x3F) |
| reset-mem-s12 | Prefetch request of carrier 0, symbol 320 | mem cycle 1 | Pending in the controller from cycle 3, row activated and read once, 420 words equal to the part and a good end mark |
| reset-proc-first-s13 | Stamp of carrier 3, symbol 325 | idx cycle 1 of the stamp FIFO | Delivered once, carrier 3 started at its resent set (section 3) |

The resets were held 768 idx cycles, 1,097 mem cycles past the set length of 1 us and
772 proc cycles. A first version released each request and found the proc reset ending
one cycle late, because Verilator returns a released port to its driver only after the
next clock edge. Each request is now forced low at its release.

```
mem: prefetch request of carrier 0 for symbol 320 at the mem side in mem cycle 1 after the end, pending in the controller from cycle 3, row 320 activated 1 and read 1 times, 420 words returned (0 differ from the part), 1 end marks, row good, 0 requests or answers of the carrier meanwhile
proc: stamp of carrier 3 symbol 325 in idx cycle 1 of the write side after the flush (predicted from idx edge 353179, taken at 353180)
```

With `+first_plant` every transfer comes one cycle earlier, in the last cycle in which
the design must drop it. The design dropped each one, and all nine new checks failed
with no other check: three in reset-idx-s14, four in reset-mem-s12 and two in the
proc reset case. `make top-tb-first-break` requires exactly that.

## 3 Carrier start after a proc reset

reset-proc-first-s13 is reset-proc-s13 with its first record after the reset stamped in
the first cycle that the stamp FIFO takes. On f7c97a5 it failed one check.

```
FAIL  carrier 3 replica bit-exact with the model  153684 non-zero samples, 75457 differ, tap 1 strobes late, first at sample 88718: RTL (202, 65), model (204, 60), model mode converge
```

The record's stamp (sample 87324) comes before the mem domain's resend of carrier 3's
configuration, which the carrier applies at 87347. The proc reset returns the processing
domain's copy of the registers to the reset values, so the RTL keeps the carrier disabled
until the resent set and starts it there, from the record. The model kept the registers
through the reset and started the carrier at the record's stamp, 23 samples earlier, so
theta started apart. The specification now states the RTL's rule in 10.1, 10.2 and 12.5.
The model clears each carrier's registers and REACQ_RATE in the reset, and the RTL is
unchanged. The model test proc_reset_start places a record 19 samples ahead of the
resent set and fails all three of its checks with the old rule.

The table below gives the runs before and after the change of the model (ef5470a).

| Run | f7c97a5 | ef5470a |
|---|---|---|
| reset-proc-first-s13 | 40 passed, 1 failed | 41 passed, 0 failed |
| Carrier 3 start in the model | 87324 | 87347 |
| `make top-tb`, 19 cases | 727 passed, 0 failed, one known miss | 768 passed, 0 failed, no known miss |
| `make model-tests` | 10 programs | 11 programs, 94 passed, 0 failed |
| `make top-tb-frontend` | 125 passed, 0 failed | 125 passed, 0 failed |
| `make top-tb-first-break` | 3 passed, 0 failed | 3 passed, 0 failed |
| `make model-tests-break` | | 11 passed, 0 failed |
| proc_reset_start with the model of f7c97a5 | | 0 passed, 3 failed |

After the change `make top-golden` gave 198 passed, 0 failed, `make model-vectors` 189
passed, 0 failed, and `make top-lint` and `make docs-check` 8 passed, 0 failed each.
`make run-30db` was not run, because its case has no processing reset and the change of
the model acts only on that event.

## 4 Not checked

No delay-buffer write reaches the controller in the first mem cycle after a mem reset,
because the reset flushes the record FIFO, so the first write is the record of section 2.
The proc reset's record was placed in reset-proc-first-s13 only, the transmit side is not
watched during its own reset, and each transfer was placed on one clock seed.
