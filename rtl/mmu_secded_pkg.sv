package mmu_secded_pkg;

  // hamming position of data bit i: the integers from 3 on that are not powers of two
  function automatic int unsigned data_position(input int unsigned index);
    int unsigned position;
    int unsigned count;
    position = 2;
    count = 0;
    while (count <= index) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        count = count + 1;
      end
    end
    return position;
  endfunction

  // check bits over 27 data bits
  function automatic logic [5:0] check27(input logic [26:0] data);
    logic [5:0] check;
    check = '0;
    for (int unsigned i = 0; i < 27; i++) begin
      for (int unsigned b = 0; b < 6; b++) begin
        if (data_position(i)[b]) begin
          check[b] = check[b] ^ data[i];
        end
      end
    end
    return check;
  endfunction

  // check bits over 32 data bits
  function automatic logic [5:0] check32(input logic [31:0] data);
    logic [5:0] check;
    check = '0;
    for (int unsigned i = 0; i < 32; i++) begin
      for (int unsigned b = 0; b < 6; b++) begin
        if (data_position(i)[b]) begin
          check[b] = check[b] ^ data[i];
        end
      end
    end
    return check;
  endfunction

  function automatic logic [33:0] encode27(input logic [26:0] data);
    logic [5:0] check;
    check = check27(data);
    return {^{check, data}, check, data};
  endfunction

  function automatic logic [38:0] encode32(input logic [31:0] data);
    logic [5:0] check;
    check = check32(data);
    return {^{check, data}, check, data};
  endfunction

  // syndrome and overall parity of a stored way word
  function automatic logic [6:0] syndrome27(input logic [33:0] word);
    return {^word, check27(word[26:0]) ^ word[32:27]};
  endfunction

  // corrected data, and status: 0 clean, 1 corrected, 2 uncorrectable
  function automatic logic [33:0] decode32(input logic [38:0] word);
    logic [5:0] syndrome;
    logic parity;
    logic [31:0] data;
    logic [1:0] status;
    syndrome = check32(word[31:0]) ^ word[37:32];
    parity = ^word;
    data = word[31:0];
    status = 2'd0;
    if (parity) begin
      status = 2'd1;
      for (int unsigned i = 0; i < 32; i++) begin
        if (syndrome == 6'(data_position(i))) begin
          data[i] = ~data[i];
        end
      end
    end else if (syndrome != 6'd0) begin
      status = 2'd2;
    end
    return {status, data};
  endfunction

endpackage
