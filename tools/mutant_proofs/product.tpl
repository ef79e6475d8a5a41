(declare-fun function_8x16 ((_ BitVec 8) (_ BitVec 16)) (_ BitVec 24))
(declare-fun function_16x16 ((_ BitVec 16) (_ BitVec 16)) (_ BitVec 32))
%%
