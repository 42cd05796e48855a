Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, and again later by reading the plan against the requirements.
Each row below is a fault that was shown with a concrete case, the fix that went into the specification, and the test or run that covers it.
Where the covering test has not yet run, or ran and failed, the status column says so, and the README lists it as a known issue.

========= ========== ============================================================ ============================================================ ============================== ==============
finding   severity   failing case                                                 fix                                                          covered by                     status
========= ========== ============================================================ ============================================================ ============================== ==============
R1        serious    Six multipliers per antenna are exactly full (307.2 M/s      Eight multipliers per antenna (75 % busy), mixer from LUT    PENDING                        PENDING
                     needed and available), so with the link clock 200 ppm fast   constant multipliers, elastic input buffer with an overflow
                     the backlog grows about 5 samples per subframe and the       flag that takes the antenna out of the next window.
                     link FIFO overflows within tens of ms.
R2        serious    W = 141 needs 216,576 cycles, 84.6 % of a subframe at        Back-to-back passes (at most one cycle per boundary), the    PENDING                        PENDING
                     51.2 MHz, before any pass overhead.                          later change moves the core clock to 56.32 MHz (76.9 %),
                                                                                  every unit timed alone at 75 MHz.
R3        moderate   A 9-bit sample of -256 with an all -1 code sums to 32,768    Channelizer output saturated symmetrically to +-255, so     PENDING                        PENDING
                     and wraps the 16-bit accumulator.                            the largest sum is 32,640.
R4        serious    A soft reset as the 20th command of a 16-deep FIFO resets    FIFO resets go through a four-phase handshake that clears   PENDING                        PENDING
                     only the core read pointer, so commands 0 to 3 (the soft     both pointers together on their own clocks; ports reopen
                     reset among them) replay forever.                            only when both sides are out of reset.
R5        serious    One strong access makes ghosts on the other codes: at        Threshold against max(running floor, current level) and a   PENDING                        PENDING
                     -6 dB, 0.16 false alarms per subframe on code 1, because     carrier leakage guard; the near-far limit is stated.
                     cross-correlation leakage is the same on every antenna.
R6        serious    After reset the floor is 0 and stays 0; after a group        The level is censored against the code's own profile mean,  PENDING                        PENDING
                     rejoins, the restart censors against a stale floor and       so restarts need no earlier state.
                     false alarms reach 4 % per code.
R7        serious    On Case 3 at -12 dB a one-position peak detects 97.7 %       Detection on a sliding energy window, timing from the        PENDING                        PENDING
                     and times 82 % within a quarter chip.                        earliest position reaching a fraction of the window peak.
R8        moderate   Raw trace is 60 Mwords/s against 51.2 Mwords/s for a         64-bit trace path in the core.                               not built                      open
                     32-bit path at 51.2 MHz, so 15 % of raw words are lost.
R9        moderate   Unrounded beam sums need 3 to 4 multipliers per square and   Beam rounded to 18 bits per rail, 40-bit metric stored as    PENDING                        PENDING
                     a 73-bit metric, 27 block RAMs for the profile.              36 bits, the same in the model.
R10       moderate   An SDRAM reset during a 4096-word trace read leaves the      Every accepted burst closes at its stated length with        PENDING                        PENDING
                     bridge waiting mid-packet and blocks register reads.         marked error words.
R11       moderate   A commit applied at the next window start, moving the        Commits take capture effect at the subframe start.           PENDING                        PENDING
                     window from 2800 to 2600, loses window n.
R12       serious    Mixer phase from a free-running counter: a group that        Mixer phase and decimation parity come from the sample      PENDING                        PENDING
                     rejoins eight samples off is 180 degrees out on the outer    count since that antenna's own SF, in RTL and model.
                     carriers, and a one-beam sum cancels a broadside access.
R13       serious    A group that returns early in subframe n still holds         Validity per window (FRAMED from the SF through the last    PENDING                        PENDING
                     window n - 1; with its links locked it is correlated         sample) and an antenna mask latched at processing start and
                     again and reported as a new access.                          kept through reporting.
R14       serious    Asynchronous clearing of the running side of a CDC FIFO on   The reset handshake of the Cross-domain FIFO reset section,  PENDING                        PENDING
                     a core soft reset lets the USB bridge sample its empty       model-checked first.
                     flag and pointers as they change.
R15       serious    Correlation of subframe n runs into subframe n + 1, so a     Capture settings switch at the subframe start, processing    PENDING                        PENDING
                     commit at the subframe start changes codes and thresholds    settings at the processing start of the same subframe.
                     while n is still being processed.
R16       moderate   Host writes after a commit, before it takes effect, enter    Shadow writes and commits are refused with status 1 while   PENDING                        PENDING
                     the committed configuration with half of the next one.       a commit is armed or captured.
========= ========== ============================================================ ============================================================ ============================== ==============
