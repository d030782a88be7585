==========================
Functional ECO patches
==========================

A functional change after release is made here, never in ``rtl/``, ``constraints/`` or
``flow/``. Each change is one patch for ``patch -p1`` against the released commit, named
``NN-short-name.patch`` so that the patches apply in order.

``make eco-tree`` copies the committed tree to ``build/eco/tree`` and applies every patch in
this folder to the copy. It fails on a patch that does not apply. The flow then runs in the
copy from the released databases, and the ECO is signed off there with its own configuration,
as the integration notes describe in section 10.

This folder holds no patch at release 1.0.
