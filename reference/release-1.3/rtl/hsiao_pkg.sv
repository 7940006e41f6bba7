// Column list of the (72,64) Hsiao SEC-DED code
package hsiao_pkg;

  // Data bit columns: the 56 bytes of weight three, then the first eight of
  // weight five, each group in increasing order.
  function automatic logic [511:0] hsiao_columns();
    logic [511:0] columns;
    int next;
    int ones;

    columns = '0;
    next = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        ones = 0;
        for (int position = 0; position < 8; position++) begin
          ones += (value >> position) & 1;
        end
        if (ones == weight && next < 64) begin
          columns[8*next +: 8] = 8'(value);
          next++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [511:0] COLUMNS = hsiao_columns();

endpackage
