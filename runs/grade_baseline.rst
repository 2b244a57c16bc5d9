Release 1.1 at the grade's period
=================================

Before any change for the 120 MHz grade, the routed block and array of release 1.1 were timed at
8.333 ns with the grade's constraints (``constraints/lph_120_func.sdc`` and
``constraints/lph_array_120_func.sdc``), on the development build of commit 5759504::

    signoff run signoff/lph_120.toml -D grade=build/lph_eco1 --only timing -j 8 --out build/signoff/lph_120_on_1_1
    signoff run signoff/lph_array_120.toml -D grade=build/lph_eco1 -D array=build/lph_array_eco1 \
        --only timing -j 4 --out build/signoff/lph_array_120_on_1_1

The block's layout is release 1.1's, so its port registers, clock tree and repair were made for
8.771 ns, and its spine outputs now have 1.0 ns from their register's clock instead of 1.31 ns.

Block
-----

Nine setup endpoints and 14 output endpoints missed at slow in ``func``, 1.57 ns in all. Hold,
recovery, removal and the ``shift`` mode passed at every corner.

::

    fail setup/func/slow_1p08V_125C: -0.25376 ns (at least 0), u_cfg_regs.u_reset_sync.release_n$_DFF_PN0_/Q
         to u_core_ctrl.u_cfg_reset_sync.meta$_DFF_P_/D; 9 of 19125 endpoints miss, by 1.284 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.055147 ns (at least 0), u_out_fifo.code_data[40]$_DFFE_PP0P_/Q
         to code_data[40]; 14 of 192 endpoints miss, by 0.2895 ns in all

.. list-table:: Path classes of release 1.1 at 8.333 ns, slow corner
   :header-rows: 1
   :widths: 30 10 12 48

   * - Class
     - Endpoints
     - Worst (ns)
     - Cause
   * - Register side's reset release into the core's synchroniser
     - 1
     - −0.254
     - The crossing is bounded by one ``clk`` period (``set_max_delay``), and the wire runs from the
       register side to the core across the block.
   * - Lane product stage (gain × exposed density)
     - 4
     - −0.210
     - A 16 × 20 multiplier in one stage (lane 1), as the plan expected.
   * - Lane stage 2 in the pocket (beat tags into ``age_product_2``)
     - 3
     - −0.144
     - The beat's tags reach lanes 12 and 13 in the north-east pocket over a long wire, into the 8 × 16
       age product.
   * - Coefficient read-back (``coef_index`` into ``coef_rdata``)
     - 1
     - −0.088
     - The read-back select of the coefficient banks.
   * - Spine outputs (``code_data``)
     - 14
     - −0.055
     - The output budget falls from 1.31 to 1.0 ns after the register's clock.

The classes that the plan named and that pass on this layout:

.. list-table:: Expected classes that pass
   :header-rows: 1
   :widths: 40 20 40

   * - Class
     - Worst (ns)
     - Note
   * - Core reset, recovery at the core's flops
     - +0.556
     - Through the repair buffers' chain from ``u_core_reset_sync``.
   * - SRAM reads (``A_DOUT`` into the capture registers)
     - +0.298
     - With release 1.1's lead of 0.24 to 0.30 ns.
   * - Chain outputs
     - +0.698
     - At the grade's budget of 1.8 ns.
   * - Pixel inputs
     - +0.197
     - ``pix_ready`` output and ``pix_valid`` into the coefficient addresses.

Array
-----

The array top on release 1.1's views gave setup +0.220 ns and hold +0.096 ns, and failed only the
block's minimum period, which its views carry from the block's own worst path::

    fail min_period/func/slow_1p08V_125C: -0.06316 ns (at least 0), u_lph0/clk; 3 of 3 endpoints miss

The chain hops between the copies are not timed by this run, because it sees the blocks through their
views. Flat timing decides them (``make grade-checks``, flat timing).
