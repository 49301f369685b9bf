s/        if (done) begin/        if (1'b1) begin/
