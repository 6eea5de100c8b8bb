.. ----------------------------------------------------------------------------
.. r10_gray_skew.rst : Gray pointer bus skew of the four FIFOs
.. ----------------------------------------------------------------------------

==========================
r10: Gray pointer bus skew
==========================

The second ask bounds the skew within each carrier FIFO's Gray pointer bus
at 400 ps. The clock targets (``make check_clock_targets``) measured it on
the routed layout of run r10 (commit ``0bce8b7``) with extracted
parasitics, one timer session a mode and corner. The skew of a bus is its
latest late data arrival less its earliest early data arrival at the
first-stage D pins of its synchronizer, counted from the launching clock
edge with the clock's latency, so it holds the launch clock skew as well.
The write count crosses from dfe_clk to the link clock and the read
pointer from the link clock to dfe_clk.

.. code-block:: text

   Mode     Bus                    Clock     Bits     SS     FF Limit  Result
   func_hs  u_fifo0.write_count    dfe_clk      7   97.4   47.4   400  PASS
   func_hs  u_fifo1.write_count    dfe_clk      7   90.1   41.8   400  PASS
   func_hs  u_fifo2.write_count    dfe_clk      7   94.2   45.2   400  PASS
   func_hs  u_fifo3.write_count    dfe_clk      7   98.1   44.2   400  PASS
   func_hs  u_fifo0.read_pointer   lclk_hs      8   62.8   32.5   400  PASS
   func_hs  u_fifo1.read_pointer   lclk_hs      8   80.8   40.1   400  PASS
   func_hs  u_fifo2.read_pointer   lclk_hs      8   86.2   41.6   400  PASS
   func_hs  u_fifo3.read_pointer   lclk_hs      8   67.6   33.8   400  PASS
   func_ls  u_fifo0.write_count    dfe_clk      7   97.4   47.4   400  PASS
   func_ls  u_fifo1.write_count    dfe_clk      7   90.1   41.8   400  PASS
   func_ls  u_fifo2.write_count    dfe_clk      7   94.2   45.2   400  PASS
   func_ls  u_fifo3.write_count    dfe_clk      7   98.1   44.2   400  PASS
   func_ls  u_fifo0.read_pointer   lclk_ls      8   63.1   32.6   400  PASS
   func_ls  u_fifo1.read_pointer   lclk_ls      8   81.1   40.2   400  PASS
   func_ls  u_fifo2.read_pointer   lclk_ls      8   86.5   41.7   400  PASS
   func_ls  u_fifo3.read_pointer   lclk_ls      8   67.9   33.9   400  PASS

The worst bus is FIFO 3's write count at 98.1 ps (SS), a quarter of the
limit. The constraints bound each bit at 300 ps from the launching clock
pin (``set_max_delay -ignore_clock_latency``), and the sign-off's slack
check passed with +62.2 ps on that bound, the worst setup path of the
block. The sign-off's crossings check passed as well.
