Cutting the pipeline model's two-sample run
===========================================

When the return owner was added to the bank pipeline model (c93a61f), its
two-sample safety run (2 pixels, 2 samples, values modulo 3, 4 operations,
4 log words) grew to 4,645,504 states and took 555 s on 4 threads where it
was first measured. The time limit of ``make model`` was raised from 300 s
to 900 s for it, where the requirements ask for the model to be cut down.

We ran the two-sample run with one constant cut at a time, each on 4
threads with other models beside it:

=====================================  ==========  ===========  ===============
two-sample run                         states      time (s)     result
=====================================  ==========  ===========  ===============
4 operations, 4 log words (as it was)  4,645,504   229          no error
4 operations, 3 log words              4,644,448   250          no error
4 operations, values modulo 2          over 2.9 M  over 179     stopped
3 operations, 4 log words              277,765     15           2 covers missed
3 operations, 3 log words              277,765     16           no error
=====================================  ==========  ===========  ===============

The number of operations drives the state count. With three operations
the log never holds more than three words, so four log words leave "log
full" and "CAS compare word alone holds an op" unreached::

  rop_bank_pipe_samples: cover "log full" not hit
  rop_bank_pipe_samples: cover "CAS compare word alone holds an op" not hit

The run now sends three operations into three log words (61418b1), as the
liveness run does. The compare-and-swap held by its compare word alone is
still reached in the three-pixel and one-pixel runs, which keep four log
words, and four and six operations stay checked there on one sample.

Four covers were added to show that the cut run still reaches the owner's
contention: a short requester owning the return places while another that
needs one asks, a two-slot accumulator owning them, the log head owning
them, and a returning operation in match meeting an owner. The first is
guarded for one pixel, where a single entry and its log head are the only
requesters; a trial copy without the guard missed it in the one-pixel run.
In the cut run they are hit 2,520, 1,568, 12,883 and 5,400 times.

``make model`` at 61418b1, one model at a time on 4 threads, with the limit
back at 300 s:

==================================  ==========  ========  ========
run                                 states      time (s)  result
==================================  ==========  ========  ========
ordering model                      1,492,528   42        no error
pipeline, two samples (cut)         277,765     11        no error
pipeline, three pixels              1,666,941   94        no error
pipeline, one pixel                 1,791,378   91        no error
pipeline, liveness                  79,067      24        no error
==================================  ==========  ========  ========

The reference model's 40 tests pass, and ``make model-pipe-valid-gate``
still ends in a counterexample (a read of an undefined entry pixel after
reset). The runs with four operations on two samples are no longer checked.
