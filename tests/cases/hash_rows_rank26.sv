// Hash rows before ways 1 and 2 were spread; ways 0 to 2 have rank 26 and hold some plain sets only in part.
package upc_hash_pkg;

  localparam int MAX_WAYS = 6;
  localparam int KEY_BITS = 28;
  localparam int INDEX_BITS = 9;

  // row of key bit k in way w at [(w * KEY_BITS + k) * INDEX_BITS +: INDEX_BITS]
  localparam logic [1511:0] HASH_ROWS = {
    224'h183e9c69c5aeb278493faecd7309a87b7df3d2bd15427ce3ec030bea,
    224'h92f0b8ab172be4e34d6f2ff33f329e42d2e3907f0127b1e3894cf483,
    224'h775ff020cff5cb3e3c5fe6427669fe8fa417f95ae2e74ed4c705a364,
    224'h879456e8534786207739853e86ad01aee9ffdff536535932727cd5e3,
    224'h88156e511c9d6129b4b10174a9e83079396f7462ef9c873a4eab5066,
    224'h22c558aad4b6b68366ad8273db24f4a6ea740644c725655cfabad393,
    168'hf6342748dd14ee0c02c8d1fbd11a239ba3b7ca4c0e
  };

endpackage
