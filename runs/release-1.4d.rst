release-1.4d: make signoff and make signoff_w6 pass every part on the final RTL
===============================================================================

At 03:10 on 30 December ``make signoff SIGNOFF_ARGS=--record`` started in a fresh clone of 7c1b52a, with ``build`` a
link to an empty cache folder, and 20 s later ``make signoff_w6 SIGNOFF_ARGS=--record`` started beside it in the same
clone and build folder, each under ``/usr/bin/time -v``. Nothing in the clone changed during the run but ``runs/signoff.csv``, to which ``--record`` writes. The RTL is that
of 5eb53a2 (the mode-switch repair, the flush confirmation and the flush round). The flow carries 4acebb2, which
buffers long register clock stubs in the route stage, and 1fe5c2e, which places the derivative's hdr_valid and
hdr_ready in the middle of its header pin row. The machine had 47 GB of memory and 24 GB of swap.

Route stage, clock stubs buffered before the detailed route, with no marker left::

   tme:    route: buffered clock pin match_out_active$_DFF_P_/CLK, slew 69.8 ps at the slow corner
   tme_w6: route: buffered clock pin u_slice.post_fifo_active$_DFF_P_/CLK, slew 93.2 ps at the slow corner

ECO stage: on ``tme`` from -11.09 ps setup and -13.30 ps hold (its own estimate at SS) to +21.62 ps and +8.05 ps in
880 s, on ``tme_w6`` from -1.55 ps and -19.13 ps to +8.69 ps and +8.00 ps in 1,715 s. Both incremental routes left
no marker, so the fallback route did not run. The base's raise resized 1 cell and added 1 in round 1 and resized 6
in round 2, none moved, as in release-1.4c. The derivative's raise round resized 3 cells, swapped 22 in threshold
and added 1 buffer, none moved ("1 of 105987 start instances moved or added since the start"), and ended at
+21.3 ps setup and +7.8 ps hold at 1.25 ns on its own estimate. Its incremental route left no marker. Its 4,968 s
were mostly waiting for memory slots and cores beside the two sign-offs.

``make signoff`` ended after 3 hours 55 minutes 52 s (largest process 21.8 GB)::

   SIGNOFF PASS tme: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tme_raise: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff: flow: exit status 0
   signoff: signoff_tme: exit status 0
   signoff: own_checks: exit status 0
   signoff: raise_checks: exit status 0
   signoff: signoff_tme_raise: exit status 0
   signoff: every part passed

``make signoff_w6`` ended after 4 hours 53 minutes 20 s (largest process 24.6 GB, the ECO stage)::

   SIGNOFF PASS tme_w6: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tme_w6_raise: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff_w6: flow: exit status 0
   signoff_w6: signoff: exit status 0
   signoff_w6: own_checks: exit status 0
   signoff_w6: raise: exit status 0
   signoff_w6: signoff_raise: exit status 0
   signoff_w6: raise_checks: exit status 0
   signoff_w6: every part passed

The lock check reads "there is no ../shared/lock, so nothing was compared", because the clone has no lock beside it.
The figures of ``tme`` and ``tme_raise`` equal those of release-1.4c (70f2a45) in every column below, since no file
that their flow reads changed between the two commits.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tme`` (1.30 ns)
     - ``tme_raise`` (1.25 ns)
     - ``tme_w6`` (1.30 ns)
     - ``tme_w6_raise`` (1.25 ns)
   * - setup slack at SS, TT, FF (func)
     - +26.3, +185.3, +252.2 ps
     - +25.2, +162.9, +230.4 ps
     - +9.1, +200.0, +270.0 ps
     - +21.3, +177.0, +247.2 ps
   * - hold slack at SS, TT, FF
     - +15.9, +11.5, +6.6 ps
     - +15.6, +11.5, +6.6 ps
     - +9.7, +9.5, +7.8 ps
     - +9.7, +9.5, +7.8 ps
   * - die area, core
     - 63,422 um2, 301.536 x 203.04 um
     - the same
     - 76,716 um2, 333.936 x 222.48 um
     - the same
   * - cells synthesized, placed, cell area
     - 87,151, 90,336, 12,845 um2
     - 87,151, 90,337, 12,845 um2
     - 92,033, 95,744, 13,497 um2
     - 92,033, 95,745, 13,497 um2
   * - power on the workload at TT
     - 119.9 mW
     - 122.4 mW
     - 146.0 mW
     - 148.9 mW
   * - static IR drop
     - 2.23% (15.6 mV)
     - 2.31% (16.2 mV)
     - 2.09% (14.6 mV)
     - 2.17% (15.2 mV)
   * - clock skew, insertion delay at SS, worst register clock slew at TT
     - 69.3 ps, 347 ps, 35.9 ps
     - 69.3 ps, 347 ps, 35.9 ps
     - 79.5 ps, 335 ps, 42.7 ps
     - 79.6 ps, 335 ps, 42.7 ps
   * - coverage of lines, branches
     - 98.8%, 98.1%
     - the same
     - 98.8%, 98.1%
     - the same
   * - mutants
     - 27 of 30 (survivors 11, 16 and 19), control 20 of 20
     - the same
     - 28 of 30 (survivors 1 and 7), control 19 of 20 (survivor 95)
     - the same
   * - own checks
     - xcheck, gating, proof, scan shift (16 chains), SLVT 0.57%, idle power 4.74%, clock report
     - scan shift (16 chains), SLVT 0.58%, idle power 4.69% at 1.25 ns
     - xcheck, gating, proof, walker proof, scan shift (16 chains), SLVT 0.62%, idle power 4.50%, clock report
     - scan shift (16 chains), SLVT 0.64%, idle power 4.46% at 1.25 ns, clock report

The sign-off's ECO count for ``tme_w6_raise`` is 25 cells resized, 1 added, none removed or moved. The figures were
written to ``runs/signoff.csv`` by ``--record``, and that file is committed with this record.

Mutant 1 of the derivative's draw inverts bit 0 of the last flushed slot in the flush round's comparison
(``rtl/tme_scan.sv``, ``member_above``), so that after a slot with an even member the next member is passed over
in that round, and after one with an odd member the slot itself counts as above. None of the sign-off bench's
twelve runs ends a flush while two slots wait, so the bench does not see it. The flush round test of 7c1b52a
(``make rotation``, ``make rotation_w6``), which checks the bound only, also passed with this mutant applied by hand
to a worktree of 7c1b52a (both widths). The better test that followed is in run rotation-2.

After the run, in the same clone and build folder, the top-level read of the views passed for every database::

   make -f scripts/checks.mk top_read VIEWS=build/tme/views TOP=tme PERIOD=1300 DATABASE=build/tme
   TOP READ PASS: tme from build/tme/views
   make -f scripts/checks.mk top_read VIEWS=build/tme/raise/round2/views TOP=tme PERIOD=1250 DATABASE=build/tme/raise/round2
   TOP READ PASS: tme from build/tme/raise/round2/views
   TOP_READ_LIMITS=signoff/tme_w6.limits.toml make -f scripts/checks.mk top_read VIEWS=build/tme_w6/views TOP=tme_w6 PERIOD=1300 DATABASE=build/tme_w6
   TOP READ PASS: tme_w6 from build/tme_w6/views
   TOP_READ_LIMITS=signoff/tme_w6.limits.toml make -f scripts/checks.mk top_read VIEWS=build/tme_w6/raise/round1/views TOP=tme_w6 PERIOD=1250 DATABASE=build/tme_w6/raise/round1
   TOP READ PASS: tme_w6 from build/tme_w6/raise/round1/views

Another layout of the derivative ran beside this run and is not part of the release. A worktree of 1fe5c2e whose
route had started at be43bc2 (run w6-pins-1) went on into ``make signoff_w6``. Its route stage buffered the clock
pins of u_slice.post_fifo_active (93.2 ps) and u_slice.scan_active (53.5 ps), its ECO stage ended at +19.35 ps and
+8.03 ps after the fallback route, and its raise round at +26.7 ps and +5.4 ps. It was stopped at 05:16, with every
part of its sign-off of ``tme_w6`` read so far passing, to keep memory for this run.

The hand-off manifests of the run, as ``make handoff`` and ``make handoff_w6`` wrote them (the GDS digests change with
each build, and the SPEF files differ in their date line)::

   # Hand-off views of tme, written by scripts/handoff_manifest.sh: database, bytes, SHA-256, file
   base          188958064  62224c5306779e058133797bb674fcebc6e6fae131887d9f9cad7719ca701c0d  build/tme/final.gds
   base          184269417  c18925691e402ab418313395ded5d2d057d1df3f411f987d1383d1073c444d90  build/tme/final.def
   base              84437  e0754143ffee329f7b1952f85eb380cf349d221274e22694b618c09d7e117f5c  build/tme/views/tme.lef
   base             441715  fe7980ef7dcc128eab64dab094cd26c8e80d18f1623837b5f50a69a81f95fc02  build/tme/views/tme_slow.lib
   base             441214  f6b9911a6e6c1a34bf675002de8ddadf5c7ac36cced1ab9124c00dd7431a8858  build/tme/views/tme_typ.lib
   base             441055  4034290d4ee0606f6224ec604752bdfafafcf8aedbd0ef17733916a07126e350  build/tme/views/tme_fast.lib
   base           11187523  b38f692d5e2dc18b73cc3b0233fcc76f51877c230e155c2ea136ac0bb79c9cf4  build/tme/views/tme.v
   base             196813  afecb5b094370a3c7a7a512cadcda6ae13dc91c2eebeb9b2242be25c263f5416  build/tme/views/tme.sdc
   base          188506983  2b6f87379f1f6b9f991f8e8ce2d0ac6605276e92e2399d47f27cd9b939a0f0f6  build/tme/final_slow.spef
   base          188506983  77e449962ace229da1eacab8a5473853658f2d075edae2b538e9e537ecf6bbe6  build/tme/final_fast.spef
   raise         188964054  1c3ac0462ff9a0ad9651fb06268e53a6f94d81e9b80273ec22418041410303c4  build/tme/raise/round2/final.gds
   raise         184268917  3892a798c2cd02c0f861aaa1504610c8066eaf0f1805ee066dafd3739330280a  build/tme/raise/round2/final.def
   raise             84437  e0754143ffee329f7b1952f85eb380cf349d221274e22694b618c09d7e117f5c  build/tme/raise/round2/views/tme.lef
   raise            441721  22c64b98567dcb1778f5ecc9dd87be131b02f1b4b2eecf8a63bbc2cc3ba5ff21  build/tme/raise/round2/views/tme_slow.lib
   raise            441228  161952eff3348b7b6d3b8787e121d52dd8e341a107e36f7cf0aee87dfbc4a8fe  build/tme/raise/round2/views/tme_typ.lib
   raise            441061  2e067e863d8ba838405eb19f06d437a80395917e8f62a690fb3cb87f036c0371  build/tme/raise/round2/views/tme_fast.lib
   raise          11187605  45a0da86df6c37fd0477532a3f3433c0d00da863a3a368ef832d396c8c6e9782  build/tme/raise/round2/views/tme.v
   raise            196033  c4318ceff82053c73277920f068311b81dbcec09ccd1f3a9bbe1d06317b7d077  build/tme/raise/round2/views/tme.sdc
   raise         188502964  fa0aa3e9a52c8dace0048d10f8f199c38f9115b20b8f908752f5f977c43fe26a  build/tme/raise/round2/final_slow.spef
   raise         188502964  f396d214776f5a32439ddd7a8b389e463a90a4704a5b85355db46867dedd0388  build/tme/raise/round2/final_fast.spef

   # Hand-off views of tme_w6, written by scripts/handoff_manifest.sh: database, bytes, SHA-256, file
   base          211839502  feb03e886e9c55f79aeec9a1a425aba1e66baf46ea63409d1629223854f9a469  build/tme_w6/final.gds
   base          208726760  cb8d3ba371222c0116d48dce41e43fae7ebc8ec79312e7327a2e8baea8e2d153  build/tme_w6/final.def
   base              84393  024370a0c40a96340e8282ba11e292fd9a8a8af2fdf14438c66d683687a71ab1  build/tme_w6/views/tme_w6.lef
   base             441751  7a394752b9f21c691421beca6a874c6497934633d21ec61a3ace80917a760c44  build/tme_w6/views/tme_w6_slow.lib
   base             441431  f8166ea1fd722eaff79d22289c82852fc9edba617674ca8ccee19d271aaf5f25  build/tme_w6/views/tme_w6_typ.lib
   base             441178  958c6a874ec7b79a99015ccb39594320df5d69b36a43a180119e95da9af30c90  build/tme_w6/views/tme_w6_fast.lib
   base           12262807  e570d850e334b23cf9c633a05fa5a909d7f8e0c8882db9c7e58d4186c976acdc  build/tme_w6/views/tme_w6.v
   base             208592  a9272bcaaf57c558930b27d843442db0722776a53b43a361dc2cbd130d3adf60  build/tme_w6/views/tme_w6.sdc
   base          206412513  450a347e1b8afa3f7896aad34e157998c12985d634af894a66433c44465bf7d8  build/tme_w6/final_slow.spef
   base          206412513  cc9ddd76f69280770d8643d4727ba9ec6b43dc03beafc4e326cf96d6af507da2  build/tme_w6/final_fast.spef
   raise         211856550  91d4bd67d0ca60c264a80074cdaffecd54390ea4cc4da894987d7b1e2acb6fa3  build/tme_w6/raise/round1/final.gds
   raise         208718241  4a086d4f3189340558ad99b072a93c7d3d906b2041e67dd70062ed9ae7e774f5  build/tme_w6/raise/round1/final.def
   raise             84393  024370a0c40a96340e8282ba11e292fd9a8a8af2fdf14438c66d683687a71ab1  build/tme_w6/raise/round1/views/tme_w6.lef
   raise            441757  cd21af788e8da88aecec434653e4074ad0c8fad28a7e1916ce173f1edfd024a8  build/tme_w6/raise/round1/views/tme_w6_slow.lib
   raise            441437  c9db585d75e2cd5eb0a4cf4c2cc30cbbe35821274f993a962d183bcfbc7c0979  build/tme_w6/raise/round1/views/tme_w6_typ.lib
   raise            441184  876a0a0dfb2c255b4e692da1a05f755670dcb3d1b913784cb864bf2f77c41e1c  build/tme_w6/raise/round1/views/tme_w6_fast.lib
   raise          12262902  2914e9afd09c9b1ee26f6b101cd8b9fef2727227800fbaaf9bc5cf287b069350  build/tme_w6/raise/round1/views/tme_w6.v
   raise            211712  b5865be4d648f8c5658cc0a958163b91a89a9295992953c7be71a1261d2908f3  build/tme_w6/raise/round1/views/tme_w6.sdc
   raise         206393732  3d85bd6d92915935dc946251a00c8152c632ccfc00209e428922916c0828e8e1  build/tme_w6/raise/round1/final_slow.spef
   raise         206393732  f47e4398140cfafb1835a4bcac5e80457c3993a039323101dad3500704bba889  build/tme_w6/raise/round1/final_fast.spef
